{
 "connections": [
  {
   "inst": "spare_c00_bufx4_0",
   "pin": "Y",
   "net": "eco_track_1"
  },
  {
   "inst": "spare_c45_nand2_0",
   "pin": "A",
   "net": "eco_track_1"
  },
  {
   "inst": "spare_c00_bufx2_0",
   "pin": "Y",
   "net": "eco_track_2"
  },
  {
   "inst": "spare_c45_nand2_1",
   "pin": "A",
   "net": "eco_track_2"
  },
  {
   "inst": "spare_c01_bufx4_0",
   "pin": "Y",
   "net": "eco_track_3"
  },
  {
   "inst": "spare_c42_nand2_0",
   "pin": "A",
   "net": "eco_track_3"
  },
  {
   "inst": "spare_c01_bufx2_0",
   "pin": "Y",
   "net": "eco_track_4"
  },
  {
   "inst": "spare_c42_nand2_1",
   "pin": "A",
   "net": "eco_track_4"
  },
  {
   "inst": "spare_c04_bufx4_0",
   "pin": "Y",
   "net": "eco_track_5"
  },
  {
   "inst": "spare_c44_nand2_0",
   "pin": "A",
   "net": "eco_track_5"
  },
  {
   "inst": "spare_c04_bufx2_0",
   "pin": "Y",
   "net": "eco_track_6"
  },
  {
   "inst": "spare_c44_nand2_1",
   "pin": "A",
   "net": "eco_track_6"
  },
  {
   "inst": "spare_c00_invx2_0",
   "pin": "Y",
   "net": "eco_track_7"
  },
  {
   "inst": "spare_c41_nand2_0",
   "pin": "A",
   "net": "eco_track_7"
  }
 ],
 "disconnections": [],
 "new_nets": [
  "eco_track_1",
  "eco_track_2",
  "eco_track_3",
  "eco_track_4",
  "eco_track_5",
  "eco_track_6",
  "eco_track_7"
 ]
}
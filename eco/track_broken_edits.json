{
 "connections": [
  {
   "inst": "_15775_",
   "pin": "A",
   "net": "_09293_"
  },
  {
   "inst": "_15776_",
   "pin": "A",
   "net": "_09294_"
  },
  {
   "inst": "_16486_",
   "pin": "A",
   "net": "_09295_"
  },
  {
   "inst": "u_col_dec._2078_",
   "pin": "A",
   "net": "_09300_"
  },
  {
   "inst": "u_read_fifo._0238_",
   "pin": "A",
   "net": "_10403_"
  },
  {
   "inst": "u_read_fifo._0240_",
   "pin": "A",
   "net": "_10404_"
  },
  {
   "inst": "u_read_fifo._0305_",
   "pin": "A",
   "net": "_10407_"
  }
 ],
 "disconnections": [],
 "new_nets": []
}
{"connections": [{"inst": "spare_c05_nand2_0", "pin": "A", "net": "u_col_enc._1416_"},
                 {"inst": "spare_c05_nand2_0", "pin": "B", "net": "u_col_enc._1608_"},
                 {"inst": "spare_c05_nand2_0", "pin": "Y", "net": "eco_n1"},
                 {"inst": "_19165_", "pin": "B", "net": "eco_n1"}],
 "disconnections": [],
 "new_nets": ["eco_n1"]}

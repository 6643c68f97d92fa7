{"connections": [{"inst": "u_col_enc._2964_", "pin": "A", "net": "_01821_"},
                 {"inst": "u_bs_ctrl._5742_", "pin": "A", "net": "_07321_"}],
 "disconnections": [],
 "new_nets": []}

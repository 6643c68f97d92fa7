# Released base layout, written by scripts/fingerprint.py (make eco-fingerprint).
# The GDS digest leaves out the dates of its BGNLIB and BGNSTR records.
def_sha256 57650928d380743a5b51133c6fd8204190235fc28dbe10147274494ab7c5b731
gds_sha256_undated 35550adfd57e865fd4e7870e12804045730d20fc334247ea2c4f2bdd7337230d

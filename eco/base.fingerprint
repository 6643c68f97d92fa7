# Released base layout, written by scripts/fingerprint.py (make eco-fingerprint).
# The GDS digest leaves out the dates of its BGNLIB and BGNSTR records.
def_sha256 9911d389682e9d7feb66773afdb22cda08a29024b0833f922f82c18075d828df
gds_sha256_undated 351ea96150c9630772eede9d0e1f23f8b87f5ea464c650017280b3a4ba2a2493

# Released base layout, written by scripts/fingerprint.py (make eco-fingerprint).
# The GDS digest leaves out the dates of its BGNLIB and BGNSTR records.
def_sha256 62747f6db751f83ab4c5e1ed336513cc122b0f0347ff44b299d08ec3c6f108f3
gds_sha256_undated ef35639d97a61d33fa5fbaea70f202271403e425588df584c8e71d6ec6434437

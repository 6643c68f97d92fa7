# Released base layout, written by scripts/fingerprint.py (make eco-fingerprint).
# The GDS digest leaves out the dates of its BGNLIB and BGNSTR records.
def_sha256 fc88d2e6852e63b4567a42451dd50bf97427569e50e9684940bf8e6949306a48
gds_sha256_undated 337f2f0b674397e94f9c3278f698fbbe9225695df1b1642494d805b4449ae17f

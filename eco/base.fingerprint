# Released base layout, written by scripts/fingerprint.py (make eco-fingerprint).
# The GDS digest leaves out the dates of its BGNLIB and BGNSTR records.
def_sha256 36792282bc1b8a8e772b4e1a2de267175748e9d99e8933a23bc443af1789b6a2
gds_sha256_undated 9393c4166a73610167878abbfa12036546cfcd7ea42f10a38b5553dd5eb0302f

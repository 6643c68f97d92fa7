# Released base layout, written by scripts/fingerprint.py (make eco-fingerprint).
# The GDS digest leaves out the dates of its BGNLIB and BGNSTR records.
def_sha256 62612ebe308ec67e1b75974f1480e11000c06312919d37ff76e3794a700964a8
gds_sha256_undated c8fa5898ecedd89bca238895c49f97d8d989992f3a4973acc1a7a3ca6b5f9b4e

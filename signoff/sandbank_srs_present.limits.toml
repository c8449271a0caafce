# Sandbank-SRS, release 1.1 laid out again with the mends on 1.0's outline: the block's own limits, unchanged
include = "signoff/sandbank_srs.limits.toml"

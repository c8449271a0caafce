# Sandbank-SRS, compact derivative with its power recovered and spare cells, on 2.0's outline: the block's own limits, unchanged
include = "signoff/sandbank_srs.limits.toml"

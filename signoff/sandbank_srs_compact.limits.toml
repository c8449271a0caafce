# Sandbank-SRS, compact derivative on a smaller outline: the block's own limits, unchanged
include = "signoff/sandbank_srs.limits.toml"

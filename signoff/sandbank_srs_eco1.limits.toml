# Sandbank-SRS, ECO 1 on the released layout: the block's own limits, unchanged
include = "signoff/sandbank_srs.limits.toml"

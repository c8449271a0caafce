# Sandbank-SRS with six window engines, in release 2.1's slot: the block's own limits, unchanged
include = "signoff/sandbank_srs.limits.toml"

# Release 1.1: the functional ECO on release 1.0's database. Its RTL and
# bench are the patched copy that make eco-source writes.
include = ["signoff/jaipur_sfg.limits.toml", "signoff/jaipur_sfg_block.toml"]
design = "build/eco/design.json"

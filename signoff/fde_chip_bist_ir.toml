# Power and static IR drop in bist mode (design review finding B4): the
# project's configuration with the power run taken from the bench's BIST
# run in bist mode. Run as
#   signoff run signoff/fde_chip_bist_ir.toml --only power,ir --out build/signoff_bist_ir
include = "signoff/fde_chip.toml"

[power]
mode = "bist"
workload = "test=bist"

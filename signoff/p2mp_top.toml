# --------------------------------------------------------------------------
# p2mp_top.toml
# Sign-off configuration of p2mp_top
# --------------------------------------------------------------------------

include = "signoff/p2mp_top.limits.toml"
design  = "designs/p2mp_top.json"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/p2mp_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/p2mp_top.shift.sdc"]

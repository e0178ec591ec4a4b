# --------------------------------------------------------------------------
# repl_walker.toml
# Sign-off configuration of repl_walker
# --------------------------------------------------------------------------

include = "signoff/repl_walker.limits.toml"
design  = "designs/repl_walker.json"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

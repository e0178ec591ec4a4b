# --------------------------------------------------------------------------
# lsp_slice.toml
# Sign-off configuration of lsp_slice
# --------------------------------------------------------------------------

include = "signoff/lsp_slice.limits.toml"
design  = "designs/lsp_slice.json"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

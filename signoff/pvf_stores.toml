# MACROS OF THE SINGLE-PORT STORES
# One fakeram_256x64 for each raw store, sorted store and accumulator, in every level but the 32-bit memory
# derivative
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

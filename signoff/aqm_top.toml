include = "signoff/aqm_top.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/aqm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aqm_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

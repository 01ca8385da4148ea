include = "signoff/aqm_slice.limits.toml"
design = "designs/aqm_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/aqm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aqm_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

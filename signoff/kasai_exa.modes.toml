# modes at 1.1 GHz
[[mode]]
name = "func"
sdc = ["constraints/kasai_exa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kasai_exa_shift.sdc"]


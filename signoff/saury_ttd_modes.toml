# The modes of the 1.125 GHz grade, release 1.3's layout and release 1.4's change: the constraints' own
# periods.
[[mode]]
name = "func"
sdc = ["sdc/saury_ttd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/saury_ttd_shift.sdc"]

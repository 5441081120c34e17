# Modes of releases 1.0 and 1.1, at the core clock of 941 ps

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power window of the workload run: full, idle or merge
[vars]
window = "full"
# Folder of the views; another layout is judged with -D build=FOLDER.
build = "build"

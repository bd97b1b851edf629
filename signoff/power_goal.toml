# Power on the workload at the typical corner, release 1.2's target
[[goal]]
figure = "power_mw"
max = 55.0

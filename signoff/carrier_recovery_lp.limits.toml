# Carrier recovery block, release 1.4: the 115 MHz product's limits with its
# power target

include = "signoff/carrier_recovery.limits.toml"

# one fifth below release 1.1 (56.17 mW), on the workload at the typical corner
[[goal]]
figure = "power_mw"
max = 45.0

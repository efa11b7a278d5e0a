# Cloverleaf-RRP slice at the slow corner, run for the static IR drop alone
include = ["signoff/rrp_slice.toml"]

# Sign-off takes power at the typical corner, and the targets are stated at SS. The macros' power is fixed
# in mW, so at 0.63 V they draw more current than at 0.7 V.
[power]
corner = "SS"

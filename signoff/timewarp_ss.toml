# Power of the routed block at the slow corner, for the integration notes
#
# Sign-off's power check runs at the typical corner. This configuration is
# the sign-off configuration with only the power corner moved to SS, and is
# run for the power check alone (make power-ss), so its verdict is PARTIAL.
include = "signoff/timewarp.toml"
name = "timewarp-ss"

[power]
corner = "SS"

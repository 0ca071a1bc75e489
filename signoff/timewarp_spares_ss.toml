# Power of release 1.2 at the slow corner, for the integration notes
#
# The release 1.2 configuration with only the power corner moved to SS, run
# for the power check alone (make spares-power-ss), so its verdict is
# PARTIAL.
include = "signoff/timewarp_spares.toml"
name = "timewarp-spares-ss"

[power]
corner = "SS"

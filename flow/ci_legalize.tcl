# Legalized copy of the global placement for the floorplan check in CI
read_db $::env(CI_GP_ODB)
detailed_placement
check_placement
write_db $::env(CI_LEGAL_ODB)

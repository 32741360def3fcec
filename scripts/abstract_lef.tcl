# The LEF abstract of a level's final database (ODB), written to LEF, for
# the pin comparison of a speed grade with the level that it replaces.
read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)

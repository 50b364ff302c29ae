# the placed top before its clock tree, where one unbuffered net reaches the taps
read_db build/corsica_pb/3_place.odb
write_db build/tests/targets_tap_spread.odb

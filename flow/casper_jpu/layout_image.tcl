# Placed top as DEF for the picture

read_db $::env(TOP_RESULTS)/3_place.odb
write_def $::env(TOP_RESULTS)/3_place.def
puts "Wrote $::env(TOP_RESULTS)/3_place.def"

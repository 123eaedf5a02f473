# abstract with every layer obstructed over the whole outline, the keep-out included, as release 1.0 handed it off
read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(BAD)
puts "views_lef_full_obstruction: $::env(BAD) written from $::env(ODB)"

# copy of a timing model with the setup of dec_redirect_valid (rising data) 50 ps later
set source [open $::env(LIB)]
set text [read $source]
close $source

set pin [string first {pin("dec_redirect_valid")} $text]
set next [string first {pin(} $text [expr {$pin + 1}]]
set setup [string first {timing_type : setup_rising;} $text $pin]
if {$pin < 0 || $setup < 0 || ($next >= 0 && $setup > $next)} {
  error "views_setup_shift: no setup arc of dec_redirect_valid in $::env(LIB)"
}
if {![regexp -start $setup -indices {rise_constraint\(scalar\) \{\s*values\("(-?[\d.]+)"\)} $text -> place]} {
  error "views_setup_shift: no rise constraint of dec_redirect_valid in $::env(LIB)"
}
lassign $place first last
set value [string range $text $first $last]
set shifted [format "%.5f" [expr {$value + 50.0}]]
set text [string replace $text $first $last $shifted]
puts "views_setup_shift: dec_redirect_valid setup, rising data, $value -> $shifted ps"

set target [open $::env(BAD) w]
puts -nonewline $target $text
close $target

# words: netlist, output, top module, then the output ports to take off
lassign $argv source output top
set ports [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

# port list of the top module
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> span]} {
  error "$source holds no module $top"
}
set names [lmap name [split [string range $text {*}$span] ,] { string trim $name }]
foreach port $ports {
  if {$port ni $names} {
    error "$top in $source has no port $port"
  }
}
set kept [lmap name $names { if {$name in $ports} continue; set name }]
set text [string replace $text {*}$span [join $kept ", "]]

# Each port becomes a wire of its width, so that its drivers stay in place
# and nothing else changes.
foreach port $ports {
  set declaration "(\\n\[ \\t\]*)output(\\s+(?:\\\[\[^\\\]\]*\\\]\\s*)?)$port\\s*;"
  if {[regsub $declaration $text "\\1wire\\2$port;" text] != 1} {
    error "$top in $source declares no output $port"
  }
}

# Spare cells (spare_<cluster>_<cell>) have open outputs and tied inputs
# and serve no function, so they are taken out and counted here.
set spares [regsub -all {\n[ \t]*[A-Za-z_][A-Za-z0-9_]*[ \t]+spare_[0-9]+_[A-Za-z0-9_]+[ \t]*\([^;]*\);} $text "" text]
puts "$output: $spares spare cells taken out, which serve no function"

set file [open $output w]
puts -nonewline $file $text
close $file

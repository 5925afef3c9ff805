# copy of a netlist without the named output ports, which stay as inner wires
lassign $argv source target
set ports [lrange $argv 2 end]

set in [open $source]
set text [read $in]
close $in

foreach port $ports {
  set header_end [string first ";" $text]
  set header [string range $text 0 $header_end]
  if {![regsub "\\m$port\\M\\s*,\\s*" $header {} header] && ![regsub ",\\s*\\m$port\\M" $header {} header]} {
    error "$source: no port $port in the module header"
  }
  set text [string cat $header [string range $text [expr {$header_end + 1}] end]]
  if {![regsub "\\moutput(\\s+(\\\[\[^\]\]+\\\])?\\s*)$port\\s*;" $text "wire\\1$port;" text]} {
    error "$source: no output declaration of $port"
  }
}

set out [open $target w]
puts -nonewline $out $text
close $out

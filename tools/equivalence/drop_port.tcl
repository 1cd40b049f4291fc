lassign $argv source target port
set file [open $source]
set text [read $file]
close $file

regsub "(\[(,\]\\s*)$port\\s*(\[,)\])" $text {\1\2} text
regsub {,\s*\)} $text ")" text
regsub "output\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;" $text "wire \\1$port;" text

set file [open $target w]
puts -nonewline $file $text
close $file

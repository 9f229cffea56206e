set ::so::volts "0.7"
set ::so::ohms [list "M4" "0.487" "M5" "0.463" "V5" "11.8"]

0,/records read, age at log write [0-9]* to [0-9]*$/s/\(records read, age at log write [0-9]*\) to [0-9]*$/\1 to 13/

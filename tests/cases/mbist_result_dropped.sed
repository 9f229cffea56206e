/^mbist ring_fault: macro 4,/d

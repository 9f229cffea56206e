# the released constraints turned into the 1.1 GHz grade's: core period, the bounds of one core
# period, the folder of the common file, and the partition's inside budget in its comment
s/^  set core_period 1000$/  set core_period 909/
s/set_max_delay 1000 /set_max_delay $core_period /
s%^source constraints/lpbk_\(quad\|top\)_common\.sdc$%source constraints/g11/lpbk_\1_common.sdc%
s/so 370 ps remain inside after uncertainty\. A PIPE output gets$/so 279 ps remain inside after uncertainty at the 909 ps period. A PIPE output gets/

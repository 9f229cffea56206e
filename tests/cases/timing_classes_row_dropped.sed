/^lpbk_top\tfunc\tTT\thold\tregisters_to_partitions\t/d

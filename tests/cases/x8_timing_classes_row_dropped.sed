/^lpbk_top_x8\tfunc\tTT\thold\tregisters_to_partitions\t/d

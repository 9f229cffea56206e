s/dropped <= (dropped & ~run_start) | drop_event;/dropped <= dropped | drop_event;/

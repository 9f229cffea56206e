s/dropped <= 1'b0;/dropped <= dropped;/

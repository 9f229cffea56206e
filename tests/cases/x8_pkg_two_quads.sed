s/localparam int QUADS = 4;/localparam int QUADS = 2;/

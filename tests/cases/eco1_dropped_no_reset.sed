/if (rst) begin/,/end else begin/{
/^ *dropped <= 1'b0;/d
}

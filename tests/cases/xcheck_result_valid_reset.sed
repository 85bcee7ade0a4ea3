s/valid_q <= 1'b0;/valid_q <= valid_q;/

s/\.enable(clk_en | rst_q)/.enable(1'b1)/

s/^\(create_clock -name clk -period \)1111 /\1555 /

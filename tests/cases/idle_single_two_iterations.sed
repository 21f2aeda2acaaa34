s/bench\.add_random_cells(\$urandom_range(LINKS - 1, 0), 6);/bench.add_random_cells($urandom_range(LINKS - 1, 0), 0);/
s/bench\.plan\[c\] = LINKS'(1) << z;/bench.plan[c] = '0;/

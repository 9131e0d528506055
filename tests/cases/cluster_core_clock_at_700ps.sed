# Core clock 200 ps shorter than the period that the cluster is built for
s/-name core_clk -period 900 /-name core_clk -period 700 /

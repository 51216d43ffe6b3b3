# Bad floorplan: an ingest pin above the pin band, a ring macro turned over
/- ing_tdata\[0\] + NET/,/FIXED/ s/FIXED ( \([0-9-]*\) [0-9-]* )/FIXED ( \1 224000 )/
/gen_part\\\[0\\\]\.u_partition\.gen_lane\\\[0\\\]\.u_ram\.u_macro fakeram_256x64/ s/) FN ;/) S ;/

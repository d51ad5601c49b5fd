# A netlist cut off among its instances
truncate_to 2000000

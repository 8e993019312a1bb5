# Drops the instance u_slice7 from the top netlist
/^ *atu_slice u_slice7 (/,/);$/d

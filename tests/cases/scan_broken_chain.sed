# Chain 3 loses its scan input: the first register's SI is tied low
s/\.SI(scan_in\[3\])/.SI(1'b0)/

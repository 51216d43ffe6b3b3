# Bad short outline: ing_tvalid moved a few nm along the west edge, its y's last digit set to 5
/- ing_tvalid + NET/,/FIXED/ s/FIXED ( 42 \([0-9]*\)[0-46-9] )/FIXED ( 42 \15 )/

# Bad short outline: lkp_valid moved a few nm along the north edge, its x's last digit set to 5
/- lkp_valid + NET/,/FIXED/ s/FIXED ( \([0-9]*\)[0-46-9] \([0-9-]*\) )/FIXED ( \15 \2 )/

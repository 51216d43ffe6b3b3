# Bad netlist for the equivalence check: the AND gate before bit 3 of partition 3's append pointer made an OR
s/^  AND2x2_ASAP7_75t_R _158585_ (/  OR2x2_ASAP7_75t_R _158585_ (/

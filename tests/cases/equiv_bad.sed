# Bad netlist for the equivalence check: the first two-input AND gate of the netlist made an OR
0,/^  AND2x2_ASAP7_75t_R / s/^  AND2x2_ASAP7_75t_R /  OR2x2_ASAP7_75t_R /

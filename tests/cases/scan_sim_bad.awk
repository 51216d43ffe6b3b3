# Bad chain list for the shift simulation: chain 3 one flop longer, chain 106 one inversion short
BEGIN { FS = OFS = "\t" }
$1 == "3" { $3 = $3 + 1 }
$1 == "106" { $4 = $4 - 1 }
{ print }

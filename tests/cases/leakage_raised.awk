# Power breakdown summary with every standard-cell Vt's leakage at SS 1% higher
BEGIN { FS = OFS = "\t" }
$2 == "leakage_vt" && $3 != "macro" && $4 == "ss_mw" { $5 = sprintf("%.4f", $5 * 1.01) }
{ print }

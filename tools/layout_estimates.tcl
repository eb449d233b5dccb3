# Estimates from the extraction rules

# Let laypnr's estimates foretell its extraction
# Without the rules, estimates go by set_layer_rc and set_wire_rc alone, which
# read the stage's clock tree 25 ps later than the routed and extracted tree.
set_extraction_rules_file $::env(KIT_RCX_RULES)

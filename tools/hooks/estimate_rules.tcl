# Wire estimates from the extraction rules

# Price the estimated wires by the extraction rules, with the spacing that each
# net's routing rule gives, and keep the rules when a platform script sets layer values
set_extraction_rules_file -flow $::env(RCX_RULES)

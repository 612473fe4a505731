# The router forecasts extraction from the kit's rules once it has them, and
# that forecast tracked sign-off's extracted slack better than the fitted
# table alone (runs/margins.rst). The table stays in force for tools
# without a forecast.
set_extraction_rules_file $::rcx_rules

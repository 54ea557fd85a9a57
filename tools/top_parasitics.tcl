# laypnr wire values for the top's estimates: the project's settings, then the platform's
# extraction rules

# The top's clock tree was built on estimates that gave its long branches about a third
# more capacitance than extraction later found, so the branches that cross the most wire
# came out up to 30 ps early once routed. With the extraction rules read, laypnr's
# estimates follow extraction.
source $::env(HES_FLOW_DIR)/common/parasitics.tcl
set_extraction_rules_file $::env(RCX_RULES)

# Spare-cell islands and the SRAMs' antenna diodes go in after repair and
# before legalization, so that detailed placement legalizes the logic
# around them. The diodes are fixed on the sites beside their pins; clock
# pins get theirs after the tree, once they are on their own nets.
source $::env(SRCH_SCRIPTS)/spares.tcl
source $::env(SRCH_SCRIPTS)/macro_diodes.tcl
srch_macro_diodes 0 0

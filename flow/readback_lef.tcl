# okenite-cg read-back: the abstract LEF over the kit's technology LEF

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(VIEW_DIR)/okenite_chip.lef

set master [[ord::get_db] findMaster okenite_chip]
puts "macro [$master getName] [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"
foreach pin [$master getMTerms] {
    puts "pin [$pin getName] [string tolower [$pin getIoType]] [llength [$pin getMPins]]"
}

# Fault case: the functional constraints at a core period of 5 ns, which the link resets'
# assertion edge cannot meet

set core_period 5.0
set core_setup_uncertainty 0.15
source constraints/func.sdc

# okenite-cg: functional mode of the 135 MHz speed grade
#
# The core clock at 7.407 ns, with 3% of it, rounded up, as setup uncertainty. The rest is
# the functional mode of the 120 MHz grade, whose core-period bounds follow core_period.
set core_period 7.407
set core_setup_uncertainty 0.223
source constraints/func.sdc

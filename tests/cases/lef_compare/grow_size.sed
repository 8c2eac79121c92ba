# Bad input of the LEF comparison: gives release 4.0's LEF a SIZE of 2,419.20 by 1,209.60 um
# (2,926,264 um2, 2:1 on the placement grid), over the die-area goal of 2,913,800 um2 and not the
# die of the routed DEF.
s/^\(  SIZE\) 2411\.52 BY 1205\.82 ;$/\1 2419.20 BY 1209.60 ;/

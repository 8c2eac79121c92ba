# Bad input of the LEF comparison: renames pin flag_crc to flag_crx, one pin missing and one added.
s/^\(  PIN\|  END\) flag_crc$/\1 flag_crx/

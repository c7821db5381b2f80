# No delay cell on either feed of the register clock
set most_pads 0

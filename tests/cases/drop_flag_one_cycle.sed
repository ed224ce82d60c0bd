# The change flag held for one lane cycle instead of four
s/drop_hold <= 2'd3;/drop_hold <= 2'd0;/

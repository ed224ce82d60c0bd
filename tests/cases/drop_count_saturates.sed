# The lane's drop count stops at 16'hFFFF instead of wrapping to 0
s/^  assign drop_count_next = drop_count + 16'd1;/  assign drop_count_next = (drop_count == 16'hFFFF) ? drop_count : drop_count + 16'd1;/

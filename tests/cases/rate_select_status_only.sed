# The mux's select held only on the two enables as STATUS shows them, without each side's view of the other
s/ & half_saw_full_seen & ~full_saw_half_seen;$/;/
s/ & full_saw_half_seen & ~half_saw_full_seen;$/;/

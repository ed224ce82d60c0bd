# Capture enable without the core reset term
s/(changed_seen | reset)/(changed_seen)/

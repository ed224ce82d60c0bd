# The answer gates opened one cycle late, by the access state alone
s/assign answer_enable = (request_seen \& (bus_state == BUS_IDLE)) | (bus_state == BUS_ACCESS);/assign answer_enable = (bus_state == BUS_ACCESS);/

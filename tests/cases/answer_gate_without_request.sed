# The answer gate opened one cycle late, with the bus state instead of the synchronized request
s/\.enable      (request_seen | (bus_state != BUS_IDLE)),/.enable      (bus_state != BUS_IDLE),/

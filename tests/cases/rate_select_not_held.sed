# Release 1.4's rate select: the mux's select follows every CONTROL write at once, also during a switch
s/^    end else if (settled_full | settled_half) begin$/    end else begin/

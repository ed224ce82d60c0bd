# Release 1.3.1's hresetn branch of the register bridge's hclk side (commit bd17ef2): straight to IDLE with the
# request low, whatever the cclk side still holds, in place of draining the request from before hresetn
/^ *if (!hresetn) begin$/,/^ *end else begin$/{
  s/^\( *\)state <= DRAIN;$/\1state <= IDLE;/
  /^ *\/\/ /d
  /^ *if (core_in_reset) begin$/d
  /^      end$/d
  s/^ *request_level <= 1'b0;$/      request_level <= 1'b0;/
}

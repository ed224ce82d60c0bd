# The register bridge no longer refuses an access while it sees the core in reset: the write in the first
# cycle after the power-up reset waits instead of ending with ERROR at once
s/^  assign refuse = core_in_reset | /  assign refuse = /

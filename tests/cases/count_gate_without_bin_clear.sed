# The count gate left shut by a clear of bin pairs with no stub in the judge stage
s/\.enable      (judge_valid | bin_clear | local_flush | rst),/.enable      (judge_valid | local_flush | rst),/

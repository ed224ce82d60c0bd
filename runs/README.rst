Runs
====

``runs.csv`` keeps one line for each stage of a run that decided something,
and each run has a short record here with its cause, fix and figures. The
``commit`` column names the commit that was built and run. A run from a clean
clone names the commit it was cloned at, and a hand-off or check on that build
names the commit whose scripts it ran. A run on the working tree names the
commit that landed the files it used, which are in that commit exactly as the
run had them.

Figures are at the SS corner for setup and at the named corner for hold, in
ps, with 5% OCV and the specification's uncertainty. Placed figures use ideal
clocks, routed ones extracted parasitics. The SRAM has only a typical timing
view, so every figure on a path through it is an estimate with a 10% derate.

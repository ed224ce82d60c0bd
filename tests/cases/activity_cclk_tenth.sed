# cclk's transitions a second in an activity run cut to a tenth, as if it had run for a tenth of the window
s/^\(set "::so::activity(cclk)" {[0-9.]*e+\)09 /\108 /

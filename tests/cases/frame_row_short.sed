# One row of the frame a site shorter: the rows check must find that the layout's row differs
s/^ROW ROW_100 \(.*\) DO 966 BY/ROW ROW_100 \1 DO 965 BY/

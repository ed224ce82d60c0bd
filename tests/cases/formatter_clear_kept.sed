# The formatter's clear no longer empties valid_product, which follows valid_position as out of a clear
s/valid_product <= 1'b0;/valid_product <= valid_position;/

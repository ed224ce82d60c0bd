# Synchronized change flag forced high in every lane's capture enable
s/(changed_seen | reset)/(1'b1 | reset)/

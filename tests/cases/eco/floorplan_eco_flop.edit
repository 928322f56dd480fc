# breaks: used spares
# reports: is a spare flop
list spare_top_g000_sdfrbpq_0 sdfrbpq -

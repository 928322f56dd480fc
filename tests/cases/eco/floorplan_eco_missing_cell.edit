# breaks: used spares
# reports: is not in the layout
list spare_top_g999_nor2_0 nor2 -

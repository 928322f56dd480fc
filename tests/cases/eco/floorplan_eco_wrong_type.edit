# breaks: used spares
# reports: listed as nand2
list {used nor2} nand2 -

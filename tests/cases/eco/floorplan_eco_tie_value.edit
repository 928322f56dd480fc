# breaks: used spares
# reports: but the list holds it at 1
connect {used nor2} A {own lo0}
list {used nor2} nor2 A=1

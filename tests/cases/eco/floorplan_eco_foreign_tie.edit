# breaks: used spares
# reports: not of its own group
connect {used nor2} A {foreign hi0}

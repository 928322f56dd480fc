# breaks: used spares
# reports: output Y is open
disconnect {used nor2} Y

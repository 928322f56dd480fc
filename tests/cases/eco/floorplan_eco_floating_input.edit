# breaks: used spares
# reports: B is floating
disconnect {used nor2} B

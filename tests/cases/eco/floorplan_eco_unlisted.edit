# breaks: spare ties
# reports: not on a tie
unlist {used nor2}

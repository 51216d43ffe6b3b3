# Unreadable report: the marker's box line misspelt
s/^\tbbox = /\tbox = /

# The first spare of the list, moved to x = 999 um, outside the die
2s/^\([^,]*,[^,]*,\)[^,]*/\1999.000/

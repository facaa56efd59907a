# instances.tsv of a power report that gives each instance its total alone
s/^\([^\t]*\t[^\t]*\)\t[^\t]*\t[^\t]*\t[^\t]*\t/\1\t/

# expect: line 1000: unparsed line
1000s/\t/ /2

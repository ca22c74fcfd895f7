# Deck that checks nothing and writes no report

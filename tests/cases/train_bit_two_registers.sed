s/^\(  logic  *\)train_off;\(.*\)$/\1train_off;\2\n\1train_off_first;/
s/train_off <= train_disable;/train_off_first <= train_disable;\n    train_off <= train_off_first;/

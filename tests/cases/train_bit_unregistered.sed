s/(transfer & ~train_off)/(transfer \& ~train_disable)/

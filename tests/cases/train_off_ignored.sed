s/(transfer & ~train_off)/transfer/

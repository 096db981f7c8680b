net22356
net22625
net22429

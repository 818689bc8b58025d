# model rules

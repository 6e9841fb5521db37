rtl.patch
model.patch
model_test.patch
bench.patch

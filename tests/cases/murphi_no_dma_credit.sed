# model: pipeline
# expect: DMA FIFO overflow
# credits leave out the DMA FIFO places
s/^  CREDIT_DMA: true;/  CREDIT_DMA: false;/

# model: pipeline
# expect: dependency only on live entries
# the row written in A1 keeps a bit whose column is cleared at the same edge
s/^  CLEAR_ADMITTED_ROW: true;/  CLEAR_ADMITTED_ROW: false;/

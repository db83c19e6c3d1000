# Supplies of the buffers and resized cells that a placement step added
#
# The flow connects supply pins only when the grid is built and in its final
# report, so every placement step that adds cells ends with this.
global_connect

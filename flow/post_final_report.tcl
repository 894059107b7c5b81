# The final report ends here: the stock step would next draw pictures in the GUI, which does not
# run on the build machine. runs/ gets its pictures from scripts/layout_image.py.
exit 0
